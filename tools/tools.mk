include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk
