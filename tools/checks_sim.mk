# ----------------------------------------------------------------------------
# checks_sim.mk  Simulator and router commands of the netlist checks
# ----------------------------------------------------------------------------
# Included by tests/checks.mk, which sets CHECKS_DIR.

CHECKS_THREADS := 2
CHECKS_SEED    := 1

# ----------------------------------------------------------------------------
# Simulation (poppy, four states)
# ----------------------------------------------------------------------------
# A netlist runs from X on the kit's cell models with their specify blocks
# off, so every cell is a zero-delay function.
CHECKS_SIM         := poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
                      --cache $(CHECKS_DIR)/cache --timescale 1ns/1ps --seed $(CHECKS_SEED)
CHECKS_SIM_NETLIST := $(CHECKS_SIM) -nospecify

# ----------------------------------------------------------------------------
# Netlist from a layout database (laypnr)
# ----------------------------------------------------------------------------
CHECKS_ROUTER := laypnr -threads $(CHECKS_THREADS) -no_splash -exit
