# setup and hold margins by stage, in ps
# Starting values. Each is to be set from the slack lost between its stage and sign-off over
# several full runs of this block.
set margin(place,setup) 60
set margin(place,hold) 0
set margin(cts,setup) 40
set margin(cts,hold) 20
set margin(global_route,setup) 25
set margin(global_route,hold) 15
set margin(detail_route,setup) 10
set margin(detail_route,hold) 8

# slew and capacitance margin of repair_design after the tree, in percent
# Repair on estimated wires left 15 pins of route-2 up to 40% over the slew limit once extracted.
set margin(slew) 20
