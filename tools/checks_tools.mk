# four-state simulation for the project's own checks

# $(call simulate,LOG,TOP,ARGUMENTS): sources, -f lists and plusargs, cells without their timing
simulate = poppy sim -nospecify --threads 4 --top $(2) $(3) > $(1) 2>&1
