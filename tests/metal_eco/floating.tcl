# two tied resets onto a new net with no driver
eco_new_net eco_floating
eco_connect {u_transpose.band\[1\].channel_register\[21\]$_DFF_P_} RESET_B eco_floating
eco_connect {status_decoded\[13\]$_DFF_P_} RESET_B eco_floating
