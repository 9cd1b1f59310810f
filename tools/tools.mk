# ----------------------------------------------------------------------
# tools.mk : tool commands of the flow
# ----------------------------------------------------------------------

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
THREADS  ?= 8

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/views.mk
-include tools/eco.mk
-include tools/rehearsal.mk
