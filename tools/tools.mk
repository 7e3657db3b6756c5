THREADS := 8

# SYNTHESIS
# The script takes RTL_FILES, TOP, NUM_TABLES, SDC, SYNTH_DIR and THREADS from the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# OpenROAD cannot read this tool's databases, so every stage also writes a DEF.
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# PICTURES
VIEWER = openroad -no_splash -threads $(THREADS) -exit
