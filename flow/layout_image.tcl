# PICTURE
# The display controls need the GUI, which does not run headless here, so the picture shows
# the default layers: cells, macros, pins and the supply grid.
read_db $::env(PSF_IMAGE_ODB)
save_image -width $::env(PSF_IMAGE_WIDTH) $::env(PSF_IMAGE_PNG)
