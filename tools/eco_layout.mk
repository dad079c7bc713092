# the metal-only change of release 1.2, in laypnr with the checks of a routed stage
ECO_PNR_RUN = $(PIN) laypnr --no-guess -exit tools/eco_stage.tcl
