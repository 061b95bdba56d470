source flow/common/layout.tcl
save_image -resolution 0.2 $::env(REPORT_DIR)/final.png
