# Foraker-ELA build

.DEFAULT_GOAL := all

-include tools/tools.mk
-include flow/synth.mk
-include flow/pnr.mk
-include tb/bench.mk
-include model/model.mk
