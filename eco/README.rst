Late changes
============

Once a release is frozen, a functional change is taken as an ECO on its
routed database, and the frozen sources stay as they are. The change to the
RTL, the model, the testbench and the case generator is kept here as a set
of patches named ``NAME_*.patch``, and ``make_copy.sh NAME DEST`` applies
them to a copy of the sources inside the repository (normally
``build/NAME/src``), with a ``design.json`` that points the bench at the
copy. The script refuses fuzz, fails if a patch does not apply, and fails
unless the committed ``tests/cases/NAME_*`` cases equal those the patched
generator writes. ``--update`` writes them instead.

Release 2.0 is a new base. It merged ECO 1 (the spread-limited flag in
report beat 0 bit 47, release 1.2) into the sources and carries a field of
spare cells, so that the next fix can change metal and vias only. The plan's
late changes section describes both, and the integration notes list the
spare table that such a fix starts from.

ECO 1
-----

``eco/eco1/`` keeps ECO 1's patches, database and picture scripts, test
targets (``eco1_tests.mk``) and sign-off configuration (``srsa_eco1.toml``),
byte for byte as they are at release 1.2's commit, 4dd7049. They run at that
commit, where they lie in ``eco/`` and ``signoff/`` and ``make eco`` calls
them (the README's Release 1.2 section says how). At this commit they are
outside the build and CI: no make target, test or ``signoff`` configuration
reads them, and ``make_copy.sh`` takes patches from ``eco/`` only.
