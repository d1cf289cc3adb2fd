# Layout picture for the run records

# Render off screen without the supply nets, at a width small enough to commit
read_db $::env(ODB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
