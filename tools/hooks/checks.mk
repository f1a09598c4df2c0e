# simulator command of the project's own checks (scripts/checks.mk)
# Four-state, cell timing off, a fixed seed and four threads so that runs repeat.
CHECK_SIMULATOR := poppy sim --seed 1 --threads 4 -nospecify
CHECK_SIMULATOR_VCD = $(CHECK_SIMULATOR) -vcd $(1)
