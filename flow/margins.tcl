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
set margin(cts,hold) 20
# Global to detailed routing lost 26.6 ps of setup in route-12 and 35.6 ps in route-13, and 31.7 ps
# of FF hold in route-14. Most of route-13's setup loss lay on one net behind a port input,
# extracted at 25.0 fF against 19.6 fF estimated. The hold loss is largest on a scan link whose
# launching branch of the tree is estimated slow, and it rose with the margin (35.9 ps in route-15,
# stopped after detailed routing), so the margin is not raised further.
set margin(global_route,setup) 40
set margin(global_route,hold) 35
# route-4 lost 13.8 ps of setup from the ECO's timing to the sign-off, over the 10 ps then set
set margin(detail_route,setup) 15
set margin(detail_route,hold) 8

# slew and capacitance margins of repair_design, in percent
# Repair on estimated wires left 15 pins of route-2 up to 40% over the slew limit once extracted.
# The ECO repairs on extracted wires and needs less.
set margin(cts,slew) 20
set margin(global_route,slew) 20
set margin(detail_route,slew) 10
