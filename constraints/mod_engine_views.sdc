# Mirror-on-drop engine constraints for timing views

# Read the top constraints without port drivers
# The extracted model would count the clock port's driver into every arc. The top's file sets its drivers
# unconditionally, so the command is stubbed out while the file is read, and restored after it.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] mod_engine.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
