source flow/common/layout.tcl
save_image -resolution 0.6 $::env(REPORT_DIR)/final.png
