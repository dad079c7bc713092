# The hand-off's constraint and timing-model stages read each mode's file twice, the
# second time once the clock tree stands. On that second reading the shift file's port
# budget for scan_en replaces the reg_clk delay that the first reading gave the port, and
# the file's next lines set it again, so the file ends as it did the first time. That
# message, for scan_en alone, is let through.
HANDOFF_RUN = $(PIN) laypnr --no-guess --allow STA-9719,STA-9738:scan_en -exit tools/pnr_stage.tcl
