# tied resets onto nearby design nets, 157 and 107 um away
eco_connect {u_chan_buffer.ch2.write_data\[15\]$_DFFE_PP_} RESET_B _01172_
eco_connect {dec_data\[39\]$_DFF_P_} RESET_B _20934_

# a tie cell's output onto a new net with two loads 68 um apart
eco_new_net eco_trial_switch
eco_connect {u_transpose.band\[1\].channel_register\[21\]$_DFF_P__7688} L_HI eco_trial_switch
eco_connect {u_transpose.band\[1\].channel_register\[21\]$_DFF_P_} RESET_B eco_trial_switch
eco_connect {status_decoded\[13\]$_DFF_P_} RESET_B eco_trial_switch

# two more tied resets, 128 and 157 um
eco_connect {lane\[1\].u_lane.result_classes\[23\]$_DFF_P_} RESET_B _07234_
eco_connect {lane\[0\].u_lane.u_emit.select_found\[2\]$_DFF_P_} RESET_B _12651_

# a name change alone keeps the wiring
eco_rename_net net3194 eco_trial_renamed
