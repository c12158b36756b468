# setup and hold margins by stage, in ps
# Each stage repairs to its margin, which must cover the slack lost to the next stage. The losses
# are recorded by run in runs/stage_slack.csv and judged by scripts/stage_margins.py. Detailed
# routing has no repair of its own: its margins are the ECO's on the routed database, and its loss
# is the one from the ECO's extracted timing to the sign-off.
# Placement to the tree before repair lost 101 ps of setup in route-4 and 151 ps in route-5, whose
# tree padded every branch to one late clock gate. With the gates resized, route-8 lost 96.5 ps
# and route-9, on the refitted RC, 130.5 ps (stitching 54 ps of it). The margin
# covers the largest.
set margin(place,setup) 155
set margin(cts,setup) 40
# Most scan links inside one clock leaf keep 15 to 20 ps of FF hold without a buffer, so a hold
# margin above 15 ps buffers nearly every link (route-16: 20 and 35 ps, 15,524 hold buffers). The
# hold margins are set from the losses that route-16's databases give with the FF fit and the
# trunk's own values (runs/hold-1.rst): 13.4 ps from global to detailed routing at a
# margin of 12 to 15 ps, against 24.4 ps on the estimate that route-16 was built with.
set margin(cts,hold) 12
# Global to detailed routing lost 26.6 ps of setup in route-12 and 35.6 ps in route-13. Most of
# route-13's loss lay on one net behind a port input, extracted at 25.0 fF against 19.6 fF estimated.
set margin(global_route,setup) 40
set margin(global_route,hold) 15
# route-4 lost 13.8 ps of setup from the ECO's timing to the sign-off, over the 10 ps then set
set margin(detail_route,setup) 15
set margin(detail_route,hold) 8

# slew and capacitance margins of repair_design, in percent
# Repair on estimated wires left 15 pins of route-2 up to 40% over the slew limit once extracted.
# The ECO repairs on extracted wires and needs less.
set margin(cts,slew) 20
set margin(global_route,slew) 20
set margin(detail_route,slew) 10
