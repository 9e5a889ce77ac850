u_regs.cfg_bad_unlocked$_DFFE_PN0P_ spare_c26r06_flop0
u_regs.read_hold[15]$_DFF_P_
u_sequencer.cir_bad$_DFFE_PN0P_
