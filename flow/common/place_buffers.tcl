# tie cells
# one tie cell for each tied pin, near the pin
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# the synthesis buffers go, so that repair can buffer by the placement, and every
# port gets its own buffer
remove_buffers
buffer_ports
