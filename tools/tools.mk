# TOOLS
SYNTH   = gatesyn
PNR     = laypnr
SIM     = poppy
EQUIV   = eqcheck
VIEWER  = openroad
SIGNOFF = signoff

THREADS ?= 6

# SYNTHESIS
# The script reads its inputs from the environment. Signoff's SDC helper may
# be sourced by the constraints, so its folder is open to them.
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_SDC_DIR  = /opt/signoff
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# $(call PNR_RUN,LOG,SCRIPT)
PNR_FLAGS      = -exit -no_splash -threads $(THREADS)
PNR_RUN        = $(PNR) $(PNR_FLAGS) -log $(1) $(2)

# PICTURES
# The router's database is not readable by the viewer, so it reads the DEF.
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -threads $(THREADS) -log $(1) $(2)

# GDS
# $(call GDS_RUN,LOG,SCRIPT,DEF,GDS,TECH,LEFS,CELL_GDS)
GDS_TOOL       = klayout
GDS_RUN        = $(GDS_TOOL) -zz -r $(2) -rd design=$(3) -rd out=$(4) -rd tech=$(5) \
                 -rd lefs="$(strip $(6))" -rd gds="$(strip $(7))" > $(1) 2>&1

# EQUIVALENCE
# $(call EQUIV_REF,TOP,OUT,REMOVED_PORTS,FILES)
EQUIV_REF      = $(SYNTH) ref --top $(1) -o $(2) $(foreach p,$(3),--remove-port $(p)) $(4)
EQUIV_RUN      = $(EQUIV) --config $(1)
EQUIV_WALL_S   = 1800
EQUIV_THREADS  = $(THREADS)

# SIGN-OFF
SIGNOFF_EARLY  = $(SIGNOFF) run -j $(THREADS) $(1) --early $(2)
