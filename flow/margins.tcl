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
# Most scan links inside one clock leaf keep 14 to 20 ps of FF hold without a buffer, so a hold
# margin above about 15 ps buffers nearly every link (route-16: 20 and 35 ps, 15,524 hold
# buffers). Since the tree stage repairs on a trial global route it lost 4.8 ps of FF hold to the
# global route in route-17 and 1.1 ps in run cts-3.
set margin(cts,hold) 12
# Global to detailed routing lost 26.6 ps of setup in route-12, 35.6 ps in route-13 and 27.7 ps in
# route-17. Most of route-13's loss lay on one net behind a port input, extracted at 25.0 fF
# against 19.6 fF estimated.
set margin(global_route,setup) 40
# Route-17, built at 15 ps, lost 38.5 ps of FF hold at global route, 17.6 ps register to register:
# the FF fit also made the clock nets early at FF. With the clock nets estimated as placed wires,
# route-17's own databases give 21.6 ps (runs/route-17.rst), which this margin covers. It lies above
# the links inside one leaf, so most of them get a buffer again (8,685 hold buffers at global
# route in run cts-3).
set margin(global_route,hold) 22
# route-4 lost 13.8 ps of setup from the ECO's timing to the sign-off, over the 10 ps then set
set margin(detail_route,setup) 15
set margin(detail_route,hold) 8

# slew and capacitance margins of repair_design, in percent
# Repair on estimated wires left 15 pins of route-2 up to 40% over the slew limit once extracted.
# The ECO repairs on extracted wires and needs less.
set margin(cts,slew) 20
set margin(global_route,slew) 20
set margin(detail_route,slew) 10
