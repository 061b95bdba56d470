source flow/common/libraries.tcl

# libraries
# the slow corner sets setup and the fast corner hold, in every flavour that synthesis used
define_corners slow fast
foreach corner {slow fast} {
  read_corner $corner $corner
}

read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
