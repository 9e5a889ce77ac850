# A registered AND of two result bits of the first resampler sample, ORed into
# the next state of the first of them, built from island c13r20 alone
set island spare_c13r20
set target {u_resampler.g_lane\[0\].g_sample\[0\].result\[4\]$_DFF_P_}
set other {u_resampler.g_lane\[0\].g_sample\[0\].result\[5\]$_DFF_P_}

proc net_of {inst pin} {
  return [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
}
set target_q [[net_of $target Q] getName]
set other_q [[net_of $other Q] getName]
set old_next [[net_of $target D] getName]
set flop_q [[net_of ${island}_flop0 Q] getName]

eco_net eco_trial_and
eco_connect ${island}_and0 A $target_q
eco_connect ${island}_and0 B $other_q
eco_connect ${island}_and0 X eco_trial_and
eco_connect ${island}_flop0 D eco_trial_and

eco_net eco_trial_or
eco_connect ${island}_or0 A $old_next
eco_connect ${island}_or0 B $flop_q
eco_connect ${island}_or0 X eco_trial_or
eco_connect $target D eco_trial_or
