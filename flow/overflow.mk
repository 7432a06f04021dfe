# global-route overflow of routed database 1, written to report 2 and log 3
# the setup takes its thread count from NUM_CORES and writes its timing checks
# into RESULTS_DIR, so both are set here to keep the run at THREADS and the
# folder of the database untouched
measure_overflow = mkdir -p $(PNR_LOGS) $(dir $(2)) && \
  OVERFLOW_DB=$(1) OVERFLOW_REPORT=$(2) RESULTS_DIR=$(dir $(2)) NUM_CORES=$(THREADS) \
  $(PNR_RUN) -log $(PNR_LOGS)/$(3).log flow/overflow.tcl

# overflow of the layout of the stages, on a copy
$(PNR_DIR)/reports/overflow.rpt: $(PNR_DIR)/final.odb $(call content_stamp,flow/overflow.tcl)
	$(call measure_overflow,$<,$@,overflow)

.PHONY: overflow
overflow: $(PNR_DIR)/reports/overflow.rpt
	cat $<

# the 2.x releases hold the final layout to no overflow
OVERFLOW_REPORT ?= $(PNR_DIR)/reports/overflow.rpt

.PHONY: overflow-check
overflow-check: $(OVERFLOW_REPORT)
	grep "^overflow " $<
	grep -q "^overflow 0 tracks on 0 gcell edges" $< || { echo "FAIL global-route overflow on the final layout"; exit 1; }
	echo "OVERFLOW PASS"
