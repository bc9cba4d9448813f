# a cell moved by one site, which a metal-only change may not do
eco_connect {dec_data\[39\]$_DFF_P_} RESET_B _20934_
set inst [[ord::get_db_block] findInst {dec_data\[39\]$_DFF_P_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
