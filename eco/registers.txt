u_regs.lock_lost$_DFF_PN0_
u_regs.read_hold[12]$_DFF_P_
