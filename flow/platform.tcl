# Libraries, wire values and cell choices shared by every stage

set_thread_count $::env(THREADS)

foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
