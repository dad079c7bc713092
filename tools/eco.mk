# equivalence of release 1.2's netlists against release 1.1's, point by point
ECO_EQUIV_RUN    = timeout 1200 $(PIN) tools/eco_equiv.sh
ECO_EQUIV_WALL_S = 600
