# Capture slice constraints for timing views

# Read the slice constraints without port drivers
# The extracted model would count the clock port's driver into every arc, so that the top reads
# hold at the slice pins about 25 ps better than it is.
set ::timing_views 1
source [file join [file dirname [info script]] mod_slice.sdc]
unset ::timing_views
