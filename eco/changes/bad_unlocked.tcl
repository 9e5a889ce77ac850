# STS_CFG.BAD_UNLOCKED and the two CIR_BAD set terms of release 1.4, made
# from spares of islands c26r06 and c26r08 (register unit) and c24r08,
# c24r12 and c24r13 (sequencer). Nets are taken from the pins that drive them
# in the release 1.3 netlist.
#
# BAD_UNLOCKED is held by spare_c26r06_flop0.
#
# NETS THAT GAIN A LOAD
# Load pins before and after, against the Liberty fanout limit of 8.
#
#   net                                  driver                      before  after
#   u_regs._0026_ (STS_CFG write)        u_regs._0512_/Y                  1      2
#   u_regs.hold_wdata[15]                u_regs.hold_wdata[15]/Q          4      5
#   spare_c26r06_flop0_scan_q            spare_c26r06_flop0/Q             1      4
#   net5817 (core reset)                 rebuffer5817/X                   5      6
#   u_regs._0025_ (STS_CFG read, low)    u_regs._0511_/Y                  3      4
#   u_regs._0191_                        u_regs._0699_/Y                  1      2
#   _2023_ (sts_busy)                    u_sequencer._611_/Y              2      3
#   _1346_ (cir_busy)                    u_sequencer._405_/Y              3      4
#   _1216_ (comb_start)                  u_sequencer.comb_start/Q         3      4
#   _2032_ (lock_lost_set)               u_tracker._5738_/Y               1      2
#   net2287 (trk_lock)                   u_tracker.trk_lock/Q             4      5
#   u_sequencer._328_ (CIR_BAD next)     u_sequencer._659_/Y              1      1

proc net_of {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  return [[$iterm getNet] getName]
}

set write_sts_cfg [net_of u_regs._0512_ Y]
set write_data [net_of {u_regs.hold_wdata\[15\]$_DFFE_PP_} Q]
set core_reset [net_of rebuffer5817 X]
set sts_cfg_select_n [net_of u_regs._0511_ Y]
set read_term [net_of u_regs._0699_ Y]
set sts_busy [net_of u_sequencer._611_ Y]
set cir_busy [net_of u_sequencer._405_ Y]
set comb_start [net_of {u_sequencer.comb_start$_DFF_PN0_} Q]
set lock_lost_set [net_of u_tracker._5738_ Y]
set trk_lock [net_of {u_tracker.trk_lock$_DFFE_PN0P_} Q]
set cir_bad_next [net_of u_sequencer._659_ Y]
set cir_bad_flop {u_sequencer.cir_bad$_DFFE_PN0P_}

# BAD_UNLOCKED
# The flop is on a free leaf of the core clock, so the multiplexer holds it
# outside STS_CFG writes. Its clear joins a reset net of the STS_CFG flops.
set bad_unlocked [net_of spare_c26r06_flop0 Q]

eco_net eco2_bad_unlocked_next
eco_connect spare_c26r06_mux0 S $write_sts_cfg
eco_connect spare_c26r06_mux0 A0 $bad_unlocked
eco_connect spare_c26r06_mux0 A1 $write_data
eco_connect spare_c26r06_mux0 X eco2_bad_unlocked_next
eco_connect spare_c26r06_flop0 D eco2_bad_unlocked_next
eco_connect spare_c26r06_flop0 RESET_B $core_reset

# READ OF BIT 15
# Bit 15 of the read word is a NAND of four terms, so the PPM_INIT term is
# forced low while STS_CFG is selected with BAD_UNLOCKED set.
eco_net eco2_read_masked
eco_connect spare_c26r08_and0 A $read_term
eco_connect spare_c26r08_and0 B $sts_cfg_select_n
eco_connect spare_c26r08_and0 X eco2_read_masked

eco_net eco2_read_term
eco_connect spare_c26r08_mux0 S $bad_unlocked
eco_connect spare_c26r08_mux0 A0 $read_term
eco_connect spare_c26r08_mux0 A1 eco2_read_masked
eco_connect spare_c26r08_mux0 X eco2_read_term
eco_connect u_regs._0955_ D eco2_read_term

# CIR_BAD SET TERMS
# busy and BAD_UNLOCKED, and with comb_start too, by the sequencer's phase
# decode; the loss of lock and trk_lock are joined by the tracker.
eco_net eco2_busy
eco_connect spare_c24r08_or0 A $sts_busy
eco_connect spare_c24r08_or0 B $cir_busy
eco_connect spare_c24r08_or0 X eco2_busy

eco_net eco2_busy_unlocked
eco_connect spare_c24r08_and0 A eco2_busy
eco_connect spare_c24r08_and0 B $bad_unlocked
eco_connect spare_c24r08_and0 X eco2_busy_unlocked

eco_net eco2_combine_unlocked_n
eco_connect spare_c24r08_nand0 A eco2_busy_unlocked
eco_connect spare_c24r08_nand0 B $comb_start
eco_connect spare_c24r08_nand0 Y eco2_combine_unlocked_n

# A held Metal2 wire runs over the output of the island's AND, so its
# multiplexer makes the AND with A0 left on its low tie.
eco_net eco2_lock_lost_unlocked
eco_connect spare_c24r13_mux0 S eco2_busy_unlocked
eco_connect spare_c24r13_mux0 A1 $lock_lost_set
eco_connect spare_c24r13_mux0 X eco2_lock_lost_unlocked
eco_keep_tie spare_c24r13_mux0 A0

eco_net eco2_combine_out_of_lock
eco_connect spare_c24r13_nor0 A eco2_combine_unlocked_n
eco_connect spare_c24r13_nor0 B $trk_lock
eco_connect spare_c24r13_nor0 Y eco2_combine_out_of_lock

eco_net eco2_unlocked_error
eco_connect spare_c24r13_or0 A eco2_lock_lost_unlocked
eco_connect spare_c24r13_or0 B eco2_combine_out_of_lock
eco_connect spare_c24r13_or0 X eco2_unlocked_error

eco_net eco2_cir_bad_next
eco_connect spare_c24r12_or0 A $cir_bad_next
eco_connect spare_c24r12_or0 B eco2_unlocked_error
eco_connect spare_c24r12_or0 X eco2_cir_bad_next
eco_connect $cir_bad_flop D eco2_cir_bad_next
