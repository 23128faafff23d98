# ------------------------------------------------------------------------------
# tools.mk : the tools that the make flow runs
# ------------------------------------------------------------------------------
# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, with OpenROAD's commands
PNR          := laypnr
PNR_RUN       = $(PNR) -exit

# Pictures and views that the place-and-route tool cannot make
OPENROAD     := openroad
OPENROAD_RUN  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# GDS merge
KLAYOUT      := klayout
KLAYOUT_RUN   = $(KLAYOUT) -zz

# Simulation and equivalence
SIM          := poppy
EQUIV        := eqcheck

# Sign-off
SIGNOFF      := signoff
