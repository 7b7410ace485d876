# Place-and-route hook, placement and reports

# Aim timing, repairs and reports at sign-off
set_signoff_aim
