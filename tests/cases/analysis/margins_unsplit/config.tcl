set setup_margin 100
set place_setup_margin 100
set sram_master fakeram_256x128
