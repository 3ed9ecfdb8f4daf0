# continuous integration, run by .ci/run on a clean checkout
SIGNOFF ?= signoff
CI_OUT := build/signoff

.PHONY: ci-model ci-drain-proof ci-function-slice ci-function-top ci-early-slice ci-early-top ci-scan-noise ci-verdicts ci-reset-skew ci-slice-ports

ci: ci-model ci-drain-proof ci-function-slice ci-function-top ci-early-slice ci-early-top ci-scan-noise ci-verdicts ci-reset-skew ci-slice-ports

ci-model:
	$(PYTHON) model/check_constants.py
	$(PYTHON) -m unittest discover -s tests/model

# the testbench on the RTL, with coverage and mutants, at both levels
ci-function-slice:
	$(SIGNOFF) run signoff/fidx_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-fidx_slice

ci-function-top:
	$(SIGNOFF) run signoff/fidx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-fidx

# scan_in random against scan_in at zero, on the RTL
ci-scan-noise: check-scan-noise-rtl

ci-drain-proof: check-drain-proof

ci-reset-skew: check-reset-skew

# the slice at its ports at each accepted QUEUE_DEPTH, clean and with the two
# planted faults that it must catch; the clean run is the faults script's own
ci-slice-ports: check-slice-ports-faults

# the own checks' summary gate on failing and clean summaries
ci-verdicts:
	bash tests/checks/verdicts.sh $(CI_OUT)/verdicts

# constraints and taps before routing: the slice on its placed database,
# the top on its synthesized netlist with the slice's placed views
ci-early-slice: slice-place
	$(SIGNOFF) run signoff/fidx_slice.toml --early build/slice/3_place.odb --out $(CI_OUT)/ci-early-fidx_slice

# the top's views come from the slice database that this run placed, so the
# top is made in a second pass that sees it
ci-early-top: slice-place
	$(MAKE) --no-print-directory top-synth TOP_SLICE_DB=build/slice/3_place.odb TOP_SLICE_SPEF= TOP_SLICE_TARGET=slice-place
	$(SIGNOFF) run signoff/fidx.toml --early build/top/1_synth.v -D slice_views=build/top/abstract --out $(CI_OUT)/ci-early-fidx
