# ADDITIONAL_LIBS names the slice's SS view only, so each corner takes the
# slice view of its own name from the same folder.
proc corner_libraries {corner} {
  switch $corner {
    ss {set libraries $::env(WC_NLDM_LIB_FILES)}
    tt {set libraries $::env(TC_NLDM_LIB_FILES)}
    ff {set libraries $::env(BC_NLDM_LIB_FILES)}
    default {error "unknown corner $corner"}
  }
  foreach view $::env(ADDITIONAL_LIBS) {
    if {![regsub {_ss\.lib$} $view "_$corner.lib" view]} {
      error "corners: $view is not an SS view"
    }
    lappend libraries $view
  }
  return $libraries
}
