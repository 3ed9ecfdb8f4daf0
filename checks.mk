CHECKS_BUILD := build/checks
CHECKS_THREADS := 3
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# final databases and netlists of both levels
CHECK_SLICE_DB ?= build/slice/6_final.odb
CHECK_SLICE_NETLIST ?= build/slice/6_final.v
CHECK_SLICE_CHAINS ?= build/slice/scan_chains.txt
CHECK_SLICE_SPEF ?= build/slice/6_final.spef
CHECK_TOP_DB ?= build/top/6_final.odb
CHECK_TOP_NETLIST ?= build/top/6_final.v
CHECK_TOP_CHAINS ?= build/top/scan_chains.txt
CHECK_TOP_SPEF ?= build/top/6_final.spef
CHECK_TOP_SDC ?= constraints/fidx.sdc
CHECK_LATENCY_REPORT ?= build/signoff/fidx/report.json

# Each check writes its log and must print a CHECK line. A script that stops
# without one is counted as failed.
define run_check
@mkdir -p $(CHECKS_BUILD)/logs
@$(1) > $(CHECKS_BUILD)/logs/$@.log 2>&1; status=$$?; \
	grep -v -e '^OpenROAD ' -e '^Features included' -e 'licensed under' $(CHECKS_BUILD)/logs/$@.log; \
	if ! grep -q '^CHECK ' $(CHECKS_BUILD)/logs/$@.log; then \
	  echo "CHECK $@ FAIL no summary line, see $(CHECKS_BUILD)/logs/$@.log" | tee -a $(CHECKS_BUILD)/logs/$@.log; \
	  status=1; \
	fi; \
	exit $$status
endef

OWN_CHECKS := check-drain-proof check-scan-slice check-scan-top check-scan-noise check-reset check-reset-skew check-slice-ports \
              check-targets-slice check-targets-top check-clock-slice check-clock-top check-latency check-flat-timing

.PHONY: own-checks check-demos signoff check-scan-noise-rtl revb-exposure check-slice-ports-faults $(OWN_CHECKS) \
        check-clock-wires-slice check-clock-wires-top

# scan shift
check-scan-slice:
	$(call run_check,$(PYTHON) scripts/scan_shift.py --level slice --netlist $(CHECK_SLICE_NETLIST) \
	  --chains $(CHECK_SLICE_CHAINS) --work $(CHECKS_BUILD)/scan_slice --threads $(CHECKS_THREADS))

check-scan-top:
	$(call run_check,$(PYTHON) scripts/scan_shift.py --level top --netlist $(CHECK_TOP_NETLIST) \
	  --chains $(CHECK_TOP_CHAINS) --slice-netlist $(CHECK_SLICE_NETLIST) --slice-chains $(CHECK_SLICE_CHAINS) \
	  --work $(CHECKS_BUILD)/scan_top --threads $(CHECKS_THREADS))

# scan_in random against scan_in at zero in func traffic, on the final
# netlists and on the RTL
SCAN_NOISE_TESTS := --test workload=1 --test cases=12 --test replies=6

check-scan-noise:
	$(call run_check,$(PYTHON) scripts/scan_noise.py --level gates --netlist $(CHECK_TOP_NETLIST) \
	  --slice-netlist $(CHECK_SLICE_NETLIST) $(SCAN_NOISE_TESTS) --work $(CHECKS_BUILD)/scan_noise_gates \
	  --threads $(CHECKS_THREADS))

check-scan-noise-rtl:
	$(call run_check,$(PYTHON) scripts/scan_noise.py --level rtl $(SCAN_NOISE_TESTS) \
	  --work $(CHECKS_BUILD)/scan_noise_rtl --threads $(CHECKS_THREADS))

# the drain's clearing implies active (mutant 90 of the slice's control draw
# is equivalent), by k-induction
check-drain-proof:
	$(call run_check,$(PYTHON) scripts/prove_drain.py --work $(CHECKS_BUILD)/drain_proof)

# reset in four states
check-reset:
	$(call run_check,$(PYTHON) scripts/reset_xcheck.py --work $(CHECKS_BUILD)/reset_xcheck)

# reset arrival skew on the index FIFO's read side
check-reset-skew:
	$(call run_check,$(PYTHON) scripts/reset_skew.py --work $(CHECKS_BUILD)/reset_skew --threads 2)

# the slice alone at its ports, at QUEUE_DEPTH 6, 8 and 16, one build thread each
check-slice-ports:
	$(call run_check,$(PYTHON) scripts/slice_ports.py --work $(CHECKS_BUILD)/slice_ports --threads 1)

# the same check on the clean RTL and on two one-line faults of the slice
check-slice-ports-faults:
	bash tests/checks/slice_ports_faults.sh $(CHECKS_BUILD)/slice_ports_faults

# utilization, channels, SLVT and hold buffers
check-targets-slice:
	$(call run_check,TARGETS_LEVEL=slice TARGETS_DB=$(CHECK_SLICE_DB) \
	  openroad -exit -no_init scripts/targets.tcl)

check-targets-top:
	$(call run_check,TARGETS_LEVEL=top TARGETS_DB=$(CHECK_TOP_DB) \
	  openroad -exit -no_init scripts/targets.tcl)

# clock skew, insertion and slew, one corner per session
check-clock-slice:
	$(call run_check,$(PYTHON) scripts/clock.py --level slice --db $(CHECK_SLICE_DB) \
	  --settings flow/fidx_slice/settings.tcl --spef "$(CHECK_SLICE_SPEF)" \
	  --work $(CHECKS_BUILD)/clock_slice --threads $(CHECKS_THREADS))

check-clock-top:
	$(call run_check,$(PYTHON) scripts/clock.py --level top --db $(CHECK_TOP_DB) \
	  --settings flow/fidx/settings.tcl --spef "$(CHECK_TOP_SPEF)" \
	  --work $(CHECKS_BUILD)/clock_top --threads $(CHECKS_THREADS))

# uncontended latency from the top's testbench
check-latency:
	$(call run_check,$(PYTHON) scripts/latency.py --report $(CHECK_LATENCY_REPORT))

# flat timing of both levels, one corner and mode to a session
FLAT_SESSIONS ?= ss:func ss:shift tt:func tt:shift ff:func ff:shift
FLAT_WORK := $(CHECKS_BUILD)/flat_timing
FLAT_INPUTS := FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) FLAT_SDC=$(CHECK_TOP_SDC) \
  FLAT_REPORTS=$(FLAT_WORK)

# A session that ends without its own PASS or FAIL line counts as failed.
check-flat-timing:
	@rm -rf $(FLAT_WORK); mkdir -p $(FLAT_WORK) $(CHECKS_BUILD)/logs; : > $(CHECKS_BUILD)/logs/$@.log
	@printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(CHECKS_THREADS) -I {} sh -c \
	  'session={}; env $(FLAT_INPUTS) FLAT_CORNER=$${session%:*} FLAT_MODE=$${session#*:} \
	   sta -no_init -exit flow/fidx/flat_timing.tcl > $(FLAT_WORK)/$$(echo {} | tr : _).log 2>&1'; \
	status=0; figures=""; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_WORK)/$$(echo $$session | tr : _).log; \
	  line=$$(grep -s -E '^flat timing: [a-z]+ [a-z]+ (PASS|FAIL)' $$log | tail -1); \
	  [ -n "$$line" ] || line="flat timing: $$session FAIL: no result line, see $$log"; \
	  echo "$$line" | awk '$$5 != "PASS" { exit 1 }' || status=1; \
	  echo "$$line" | tee -a $(CHECKS_BUILD)/logs/$@.log; \
	  figures="$$figures$${figures:+; }$${line#flat timing: }"; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "CHECK flat_timing $$verdict $$figures" | tee -a $(CHECKS_BUILD)/logs/$@.log; \
	exit $$status

# clock wires and rules of a Rev B database against its Rev A start
CHECK_SLICE_START ?= build/slice/6_final.odb
CHECK_TOP_START ?= build/top/6_final.odb

check-clock-wires-slice:
	$(call run_check,CLOCK_WIRES_LEVEL=slice CLOCK_WIRES_START=$(CHECK_SLICE_START) CLOCK_WIRES_FINAL=$(CHECK_SLICE_DB) \
	  openroad -exit -no_init scripts/clock_wires.tcl)

check-clock-wires-top:
	$(call run_check,CLOCK_WIRES_LEVEL=top CLOCK_WIRES_START=$(CHECK_TOP_START) CLOCK_WIRES_FINAL=$(CHECK_TOP_DB) \
	  openroad -exit -no_init scripts/clock_wires.tcl)

# Rev B exposure, a planning figure for the ECO and no check: hold endpoints
# under 5 ps and pins over 90 ps at any corner and mode, one session each
CHECK_SLICE_VIEWS ?= build/slice/views

revb-exposure:
	$(PYTHON) scripts/revb_exposure.py --slice-db $(CHECK_SLICE_DB) --slice-spef $(CHECK_SLICE_SPEF) \
	  --top-db $(CHECK_TOP_DB) --top-spef $(CHECK_TOP_SPEF) --slice-views $(CHECK_SLICE_VIEWS) \
	  --work $(CHECKS_BUILD)/revb_exposure --threads $(CHECKS_THREADS)

# every check runs, whether or not an earlier one failed
OWN_CHECK_LOGS := $(addprefix $(CHECKS_BUILD)/logs/,$(addsuffix .log,$(OWN_CHECKS)))

own-checks:
	@rm -f $(OWN_CHECK_LOGS)
	-@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory -k $(OWN_CHECKS)
	@cat $(OWN_CHECK_LOGS) 2>/dev/null | grep '^CHECK ' > $(CHECKS_BUILD)/summary.txt; \
	echo; cat $(CHECKS_BUILD)/summary.txt; \
	sh scripts/verdicts.sh $(CHECKS_BUILD)/summary.txt $(words $(OWN_CHECKS))

# The own checks again on the Rev B databases, in a folder of their own. The
# ECO adds no flop and changes no RTL, so the scan chains are Rev A's, and the
# checks that read only the RTL or the bench (drain proof, four-state reset,
# reset skew, slice at its ports, latency) are not repeated. Flat timing reads the Rev B SDC. The clock wires
# are compared with the Rev A databases in this run only.
REVB_OWN_CHECKS := check-scan-slice check-scan-top check-scan-noise check-targets-slice check-targets-top \
                   check-clock-slice check-clock-top check-flat-timing check-clock-wires-slice check-clock-wires-top
REVB_CHECK_VARS := CHECKS_BUILD=$(CHECKS_BUILD)/revb \
  CHECK_SLICE_DB=build/slice_revb/6_final.odb CHECK_SLICE_NETLIST=build/slice_revb/6_final.v \
  CHECK_SLICE_SPEF=build/slice_revb/6_final.spef CHECK_TOP_DB=build/top_revb/6_final.odb \
  CHECK_TOP_NETLIST=build/top_revb/6_final.v CHECK_TOP_SPEF=build/top_revb/6_final.spef \
  CHECK_TOP_SDC=eco/fidx_revb.sdc

.PHONY: own-checks-revb
own-checks-revb:
	@mkdir -p $(CHECKS_BUILD)/revb
	$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory own-checks $(REVB_CHECK_VARS) "OWN_CHECKS=$(REVB_OWN_CHECKS)"

# Both levels are built first, to GDS and the slice's views. Each step after
# that runs after a failure of the one before, so that one run shows every
# miss: the Rev A sign-off of both levels, the own checks, then the Rev B ECO
# of both levels on those databases (make eco), its sign-off and the own checks
# on the Rev B databases. Only SIGNOFF PASS on all four configurations and
# every own check passing at both revisions make the target pass, so SIGNOFF
# OPEN is listed and fails it too. The logs and summaries of the last run are
# removed first, so that a build that fails leaves no old verdict behind.
SIGNOFF_BUILDS ?= slice-views top-gds
SIGNOFF_DESIGNS := fidx_slice fidx fidx_slice_revb fidx_revb

signoff: $(SIGNOFF_BUILDS)
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(foreach design,$(SIGNOFF_DESIGNS),$(CHECKS_BUILD)/signoff_$(design).log) \
	  $(CHECKS_BUILD)/summary.txt $(CHECKS_BUILD)/revb/summary.txt
	-signoff run signoff/fidx_slice.toml --out build/signoff/fidx_slice -j $(NUM_CORES) \
	  > $(CHECKS_BUILD)/signoff_fidx_slice.log 2>&1
	-signoff run signoff/fidx.toml --out build/signoff/fidx -j $(NUM_CORES) \
	  > $(CHECKS_BUILD)/signoff_fidx.log 2>&1
	-@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory own-checks
	-@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory signoff-revb
	-@$(MAKE) -f $(CHECKS_MAKEFILE) --no-print-directory own-checks-revb
	@status=0; \
	for design in $(SIGNOFF_DESIGNS); do \
	  verdict=$$(grep -s -o '^SIGNOFF [A-Z]*' $(CHECKS_BUILD)/signoff_$$design.log | tail -1); \
	  echo "$$design: $${verdict:-no verdict, see $(CHECKS_BUILD)/signoff_$$design.log}"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || status=1; \
	done; \
	sh scripts/verdicts.sh $(CHECKS_BUILD)/summary.txt $(words $(OWN_CHECKS)) || status=1; \
	sh scripts/verdicts.sh $(CHECKS_BUILD)/revb/summary.txt $(words $(REVB_OWN_CHECKS)) || status=1; \
	if [ $$status -eq 0 ]; then echo "signed off"; else echo "not signed off"; fi; \
	exit $$status

# each check on an input that must fail it
check-demos:
	CHECKS_BUILD=$(CHECKS_BUILD) bash tests/checks/demonstrate.sh
