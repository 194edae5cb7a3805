# place and route runs on laypnr, which takes the OpenROAD flow's scripts
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_TOOL = $(OPENROAD_EXE)
LAYOUT_TOOL_VERSION = $(shell $(OPENROAD_EXE) -version 2>/dev/null)
