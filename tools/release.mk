# equivalence of a synthesized netlist against another release's final netlist, every point
# equal but those listed
RELEASE_EQUIV_RUN    = timeout 1200 $(PIN) tools/release_equiv.sh
RELEASE_EQUIV_WALL_S = 600
