# Functional ECO 1: tests of the patched copy of the release 1.1 sources

.PHONY: eco-src eco-cases-test eco-model-test eco-bench eco-xprop eco-xprop-negative

ECO_BUILD ?= $(ROOT)/build/eco1
ECO_SRC ?= $(ECO_BUILD)/src
ECO_CASES_CHECK := $(ECO_BUILD)/cases-check
ECO_JOBS ?= 4

eco-src:
	$(ROOT)/eco/make_copy.sh $(ECO_SRC)

# The eco1_* cases come from the patched generator, and every other case
# still comes from the release 1.1 generator unchanged.
eco-cases-test: eco-src
	rm -rf $(ECO_CASES_CHECK)
	PYTHONDONTWRITEBYTECODE=1 python3 $(ROOT)/tests/gen_cases.py --out $(ECO_CASES_CHECK) > /dev/null
	diff -r --exclude=README.rst --exclude='eco1_*' $(ECO_CASES_CHECK) $(ROOT)/tests/cases
	for file in $(ROOT)/tests/cases/eco1_* $(ECO_SRC)/tests/cases/eco1_*; do \
		name=$$(basename $$file); \
		cmp $(ROOT)/tests/cases/$$name $(ECO_SRC)/tests/cases/$$name || exit 1; \
	done

eco-model-test: eco-src
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/srsa_model.py --self-test

eco-bench: eco-src
	cd $(ROOT) && signoff run signoff/srsa_eco1.toml -j $(ECO_JOBS) --out build/signoff-eco1-bench --only lock,design,bench

eco-xprop: eco-src
	$(ROOT)/tb/xprop/run_xprop.sh --rtl $(ECO_SRC)/rtl --work $(ECO_BUILD)/xprop

# run_negative.sh damages the RTL beside it, so the copy's own script is
# run on the copy's RTL. Its work folder is build/xprop/negative inside the
# copy.
eco-xprop-negative: eco-src
	$(ECO_SRC)/tb/xprop/run_negative.sh
