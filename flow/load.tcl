# Kit views and the previous stage's database
set build $::env(BUILD_DIR)
set kit $::env(KIT)
set_thread_count $::env(THREADS)

# ASAP7's Liberty warns about timing groups on output pins, harmlessly
suppress_message STA 1212

# Stages that repair hold set corners to {slow fast} before sourcing this file, and the views
# of one corner set it to that corner
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] == 1} {
  foreach lib $::env(KIT_[string toupper $corners]_LIBS) {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(KIT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  source $::env(KIT_PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(KIT_DONT_USE_CELLS)
}
