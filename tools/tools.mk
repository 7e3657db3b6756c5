THREADS := 8

# SYNTHESIS
# The script takes RTL_FILES, TOP, NUM_TABLES, SDC, SYNTH_DIR and THREADS from the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# OpenROAD cannot read this tool's databases, so every stage also writes a DEF. Options that only
# this tool takes are sourced by flow/common.tcl from LAYOUT_OPTIONS.
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export LAYOUT_OPTIONS := tools/layout.tcl

# PICTURES, EXTRACTION OF THE VIEWS AND GDS
VIEWER = openroad -no_splash -threads $(THREADS) -exit
export EXTRACTOR = $(VIEWER)

# PORT ARCS ON SIGN-OFF'S EXTRACTION
# laypnr's delay calculator read 43.4 fF of effective load on a macro clock net where OpenROAD and
# sign-off read 50.3 fF, 1.8 ps of hold at a port, so OpenROAD times these arcs (README.rst).
ARC_TIMER = $(VIEWER)
STREAM = klayout -zz -r

# The views' LEF and Liberty begin with a comment that names the writer, which the committed hand-off
# copies must not carry, so it is dropped from the built views.
DROP_WRITER_NOTE = sed -i -e '1{/^\/\* generated-by: .*\*\/$$/d;/^\# generated-by: /d}'

# Every command that the flow, the checks and CI call.
TOOL_COMMANDS := signoff verilator gatesyn laypnr eqcheck poppy openroad klayout
tools-present:
	@for command in $(TOOL_COMMANDS); do \
		command -v $$command >/dev/null 2>&1 || { echo "$$command is not installed"; exit 1; }; \
	done; echo "tools present: $(TOOL_COMMANDS)"
