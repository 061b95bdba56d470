read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# port_clk moved from the south edge to the north edge
set term [$block findBTerm port_clk]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
write_db $::env(OUTPUT)
