# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/palmira_rast/route.tcl
