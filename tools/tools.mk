# ----------------------------------------------------------------------
# tools.mk
# Tool commands and their options
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------

SYNTH_THREADS := 8

SYNTH_ENV = SYNTH_TOP=$(DESIGN)                                   \
            SYNTH_OUT=$(SYNTH_DIR)                                \
            SYNTH_FILES='$(RTL_FILES)'                            \
            SYNTH_PARAMETERS='$(PARAMETERS)'                      \
            SYNTH_CELL_LIBS='$(SLOW_LIBS)'                        \
            SYNTH_MACRO_LIBS='$(MACRO_LIBS)'                      \
            SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)'   \
            SYNTH_WIRE_RC=$(WIRE_RC)                              \
            SYNTH_SDC=$(FUNC_SDC)                                 \
            SYNTH_SDC_DIR=$(SIGNOFF_HOME)                         \
            SYNTH_THREADS=$(SYNTH_THREADS)                        \
            DONT_USE_CELLS='$(DONT_USE_CELLS)'

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_COMMAND = env $(SYNTH_ENV) gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------
# Place and route: laypnr
# ----------------------------------------------------------------------

PNR_THREADS := 8

PNR_COMMAND = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# ----------------------------------------------------------------------
# GDS merge: KLayout in batch mode, on a script that the final stage writes
# ----------------------------------------------------------------------

GDS_MERGE = klayout -zz -r

# ----------------------------------------------------------------------
# Equivalence: eqcheck, against a reference written by gatesyn
# ----------------------------------------------------------------------

EQ_THREADS := 4
EQ_WALL_S  := 600

EQ_ENV = EQ_TOP=$(DESIGN)                                         \
         EQ_FILES='$(RTL_FILES)'                                  \
         EQ_PARAMETERS='$(PARAMETERS)'                            \
         EQ_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)'                     \
         EQ_STAGES=$(SYNTH_DIR)/stages                            \
         EQ_CONSTANTS='scan_en:0'                                 \
         EQ_RESETS='rst_n:0 preset_n:0'                           \
         EQ_RESET_CYCLES=4                                        \
         EQ_REMOVED_PORTS='scan_out'                              \
         EQ_CLOCKS='clk pclk'                                     \
         EQ_THREADS=$(EQ_THREADS)                                 \
         EQ_WALL_S=$(EQ_WALL_S)

EQ_SCRIPTS = tools/eqcheck.sh tools/remove_ports.py
EQ_COMMAND = env $(EQ_ENV) tools/eqcheck.sh

# ----------------------------------------------------------------------
# Simulation: poppy, scan shift and four-state reset runs
# ----------------------------------------------------------------------

SIM_THREADS := 4

SIM_OPTIONS = --cells $(CELL_MODELS) --macros '$(MACRO_MODELS)' --threads $(SIM_THREADS)

SCAN_SHIFT_COMMAND  = tools/scan_shift.sh $(SIM_OPTIONS)
RESET_CHECK_COMMAND = tools/reset_check.sh $(SIM_OPTIONS)
