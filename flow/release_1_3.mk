# release 1.3: the RTL of rtl/ laid out anew with the stages of flow/, inside
# the outline and pins of release 1.0, which releases 1.1 to 1.2.1 kept
R13_DIR = build/r13
R13_PNR = $(R13_DIR)/pnr
R13_SYN = $(R13_DIR)/syn
R13_VIEWS = $(R13_DIR)/views
R13_CHECKS = $(R13_DIR)/checks

# settings of the stages that differ from release 1.0
# scan chains, spare cells and revision ties
R13_BASE_SETTINGS = SCAN_BALANCE=1 BASE_SPARES=1 REVISION_TIES=required SPARE_FLOPS='spare_*_flop' \
  FROZEN_OUTLINE=1.0
# power: the kit's small cells in synthesis and layout, flops at RVT, and
# power recovery on paths with slack down to a margin for the wires to come
R13_POWER_SETTINGS = SYNTH_SMALL_CELLS='*x1p*_ASAP7*' DONT_USE_CELLS='*x1p*_ASAP7* SDF* ICG* DFFHQx4*' \
  SCAN_FLOP_VT=R RECOVER_POWER=100 RECOVER_POWER_MARGIN=20
# bounds of the checks: release 1.2's cells' power at TT (run 62) less a tenth
# at full load and no more at half rate and idle, and its leakage at SS
R13_CHECK_SETTINGS = POWER_MAX_MW='full=21.003 half=13.733 idle=2.745' LEAKAGE_MAX_MW='SS 0.3205'
R13_FLOW_SETTINGS = $(R13_BASE_SETTINGS) $(R13_POWER_SETTINGS)

# the thread counts that built the recorded layout, which the stages repeat
# byte for byte only on these
R13_THREADS = NUM_CORES=8 THREADS=4

R13_SETTINGS = DESIGN=releases/1.3.json SYN_DIR=$(R13_SYN) PNR_DIR=$(R13_PNR) \
  SYNTH_NETLIST_FILES=$(R13_SYN)/tiznit_nlc.v VIEWS_DIR=$(R13_VIEWS) CHECKS_DIR=$(R13_CHECKS) \
  $(R13_THREADS) $(R13_FLOW_SETTINGS)
R13_MAKE = $(MAKE) --no-print-directory $(R13_SETTINGS)

$(eval $(call layout_release,1.3,R13))
