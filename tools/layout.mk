# place and route runs on laypnr, which takes the OpenROAD flow's scripts
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_TOOL = $(OPENROAD_EXE)
LAYOUT_TOOL_VERSION = $(shell $(OPENROAD_EXE) -version 2>/dev/null)

# laypnr's tree builder spends skew on setup unless it is bounded; the slice keeps
# its port registers and memories within a few ps of the mean arrival
export SLICE_CTS_ARGS = -max_skew 15
