SYNTH = gatesyn
SYNTH_THREADS = 3
export SYNTH_THREADS

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
EQCHECK_LIBS = $(ASAP7_SS_LIBS) $(MACRO_LIBS)
export EQCHECK_LIBS

SYNTH_INPUTS = tools/synth.tcl tools/synthesis.mk

# gate-level lint, cells modelled by our own files
synth_lint = $(SYNTH) lint --top $(1) $(addprefix --ours ,$(MODELS)) $(2)

# synthesis: top, folder, constraints, sources, extra words
synthesize = mkdir -p $(2) && $(SYNTH) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) $(5) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# equivalence of a netlist with the RTL: folder, top, netlist, hints, extra words, sources
equivalence = sh tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6)
