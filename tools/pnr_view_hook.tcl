# Place-and-route hook, timing views

# Write plain arcs: the database keeps the sign-off aim of placement
set_signoff_aim -off
