# Read by make after a Verilator model's own makefile, in its object folder.
# The initial blocks of the top-level testbench end up in one generated file of about 14 MB,
# which takes about 15 minutes to compile at -Os and under a minute at -O0. Its code waits on
# events and calls the reference model, so every file over 4 MB is compiled without
# optimization, and without the precompiled header, which was made for -Os.
VERILATED_LARGE_OBJECTS := $(patsubst ./%.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M))
$(VERILATED_LARGE_OBJECTS): OPT_FAST := -O0
$(VERILATED_LARGE_OBJECTS): VK_PCH_I_FAST := -include $(VK_PCH_H)
