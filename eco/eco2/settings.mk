# ECO 2: the register port after its own reset, metal-only on release 1.2's layout
ECO_METAL = 1
