# equivalence of a synthesized netlist against another release's final netlist, every point
# equal but those listed; four runs of the checker, each under the wall budget
RELEASE_EQUIV_TIMEOUT_S = 2400
RELEASE_EQUIV_RUN       = timeout $(RELEASE_EQUIV_TIMEOUT_S) $(PIN) tools/release_equiv.sh
RELEASE_EQUIV_WALL_S    = 600

# equivalence of one netlist, synthesized or final, against the RTL; each leg took 25 s
# or less on two cores
NETLIST_RTL_TIMEOUT_S = 480
NETLIST_RTL_RUN       = timeout $(NETLIST_RTL_TIMEOUT_S) $(PIN) tools/netlist_rtl_equiv.sh
NETLIST_RTL_WALL_S    = 300
