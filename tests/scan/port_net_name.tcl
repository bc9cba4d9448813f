# pt_out[0] gets a port buffer whose input net keeps the port's name, as a
# buffer added without renaming leaves it. Writes the database.
read_db $::env(NAME_ODB)
set block [ord::get_db_block]

set port [$block findBTerm pt_out\[0\]]
set net [$port getNet]
if {[$net getName] ne [$port getName]} {
    $net rename [$port getName]
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_pt_out_0]
set output [odb::dbNet_create $block port_buffer_pt_out_0_net]
$port disconnect
$port connect $output
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
puts "port_net_name: [$net getName] now feeds port_buffer_pt_out_0"

write_db $::env(NAME_OUT_ODB)
