.PHONY: eco-start

# ECO OF A RELEASED LAYOUT
# The start database is the released layout, built again through the
# unchanged flow from the release's RTL into a folder of its own.
ifneq ($(ECO_START_DIR),)
ECO_START    = $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/1_synth.v $(ECO_START_DIR)/reports/scan_chains.rpt

# The lane is brought up to date first, because the start's own make would
# pass its build folder on to the lane's.
eco-start:
ifeq ($(LANE_REFRESH),1)
	@$(MAKE) --no-print-directory LEVEL=$(LANE) abstract
endif
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD=$(ECO_START_DIR) RTL_SWAP="$(ECO_START_RTL)" \
	  THREADS=$(ECO_START_THREADS) ECO_START_DIR= LANE_REFRESH=0 final

$(ECO_START): eco-start
	@test -f $@
endif
