# Every run gets the same eight threads on the same cores, so that results repeat.
THREADS     ?= 8
CPUS        ?= 0-7
PIN          = taskset -c $(CPUS)

# synthesis
SYNTH_RUN    = $(PIN) gatesyn tools/synth.tcl

# placement and routing; --no-guess stops at a constraint that matches nothing,
# and the hook names the end checks of each stage
# With a scene for each corner (hold_fast_derates, both outlines from release 1.7),
# every corner's libraries are read without a corner and the scenes pick theirs, which
# the router reports as cells met again in a later library; that message alone is let
# through.
PNR_RUN      = $(PIN) laypnr --no-guess --allow STA-9719 -exit tools/pnr_stage.tcl

# equivalence of the last netlist against the RTL
EQUIV_RUN    = $(PIN) tools/equiv.sh
EQUIV_WALL_S = 1800

# pictures
IMAGE_RUN    = QT_QPA_PLATFORM=offscreen $(PIN) openroad -gui -no_init -exit

# reading the hand-off views back
VIEW_CHECK_RUN = $(PIN) openroad -no_init -no_splash -exit

# reports on a database of the flow
REPORT_RUN   = $(PIN) laypnr -exit

# the sign-off's extraction of the layout in a stage, where the outline asks for it
export EXTRACT_RUN = $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit
