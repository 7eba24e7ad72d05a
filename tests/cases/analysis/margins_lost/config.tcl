set setup_margin 10
set place_setup_margin 100
