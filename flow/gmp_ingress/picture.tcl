# ==============================================================================
# picture.tcl  Layout picture of a top database
# ==============================================================================

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
save_image -resolution 0.2 $::env(BUILD_DIR)/layout.png
