# Verilator builds compile without the precompiled header of verilated.mk.
# Its include of the header fell back to a missing file in three CI runs, once
# with a single compile job, so no build depends on it.
VERILATOR_NO_PCH := -MAKEFLAGS VK_PCH_I_FAST= -MAKEFLAGS VK_PCH_I_SLOW=
