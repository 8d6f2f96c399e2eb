# SIMULATION
# Four-state runs from an unknown start. Cell models run without their
# specify blocks, so a netlist behaves as at zero delay.
# $(call SIM_RUN,FILE_LIST,TOP_MODULE,SEED)
SIM_FLAGS = -nospecify --threads $(THREADS)
SIM_RUN   = $(SIM) sim -f $(1) $(SIM_FLAGS) --top $(2) --seed $(3)

# A netlist run that starts every cell from a random state, as at power-up.
# $(call SIM_RUN_RANDOM,FILE_LIST,TOP_MODULE,SEED)
SIM_RUN_RANDOM = $(call SIM_RUN,$(1),$(2),$(3)) -initreg random:$(3)
