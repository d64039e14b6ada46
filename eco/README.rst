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

ECO 1's patches, scripts and sign-off configuration stay at release 1.2's
commit. The README says how each earlier release is rebuilt.
