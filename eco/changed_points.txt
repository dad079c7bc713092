# compare points where the netlists of release 1.2 differ from those of release 1.1, as the equivalence checker names them
u_regs.intake_enable$_SDFFE_PP1P_:data
