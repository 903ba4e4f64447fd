# Usage: openroad -exit with DEF_FILE, PICTURE, PICTURE_RESOLUTION (um a pixel) and PLATFORM_DIR set.
# The viewer needs the LEFs, then the DEF; it draws only inside gui::show, which QT_QPA_PLATFORM=offscreen
# keeps off screen.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

set picture_commands {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show $picture_commands false
