# Layout picture of a database for runs/: openroad -gui is not needed, save_image renders headless
# Usage: QT_QPA_PLATFORM=offscreen ODB=build/.../3_place.odb PNG=runs/NAME.png openroad -no_splash -exit scripts/layout_picture.tcl
# then, for runs/, magick NAME.png -resize 600x -colors 128 PNG8:NAME.png

read_db $::env(ODB)

# supply nets hide the cells at this scale
save_image -resolution 0.15 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PNG)
