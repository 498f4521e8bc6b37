# ----------------------------------------------------------------------
# abstract_bad.sed
# Abstract with a covered and an extra open M6/M7 track
# ----------------------------------------------------------------------

# An M7 obstruction of 0.5 x 10 um at x = 100 um covers the reserved tracks
# at 100.176 and 100.496 um over part of the die
/^    LAYER M7 ;$/a\
     RECT  100.0000 50.0000 100.5000 60.0000 ;

# The M6 strip between the reserved tracks at 100.176 and 100.496 um is
# dropped, which opens four M6 tracks that the cluster does not own
/^     RECT  0\.0000 100\.2240 302\.0760 100\.4480 ;$/d
