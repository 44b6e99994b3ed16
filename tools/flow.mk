# ------------------------------------------------------------------------------
# flow.mk   Tool command lines of the implementation flow
# ------------------------------------------------------------------------------

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

SYNTH_EFFORT  ?= medium
SYNTH_VERSION  = gatesyn --version
SYNTH_CMD      = gatesyn tools/synth.tcl

# ------------------------------------------------------------------------------
# Place and route (laypnr, which takes OpenROAD's Tcl)
# ------------------------------------------------------------------------------

PNR_VERSION    = laypnr -version
PNR_CMD        = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# Checks and netlist writing read the layout on fewer threads. They have a
# command of their own, because a thread count set on a target would reach
# the layout stages behind it and change their stamps.
CHECK_THREADS ?= 4
CHECK_PNR_CMD  = laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Open tools
# ------------------------------------------------------------------------------

# Pictures come from OpenROAD, since laypnr draws none and OpenROAD can't
# read laypnr's database: the picture step reads the DEF.
VIEWER_CMD     = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -no_splash -exit
SIGNOFF_CMD    = signoff

export SYNTH_THREADS SYNTH_EFFORT
