# Timing libraries of both corners

define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty -corner fast $lib
}
