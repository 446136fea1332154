# the south port's parasitics read onto the west copy a second time, as a wrong instance path would, so that every
# net inside u_port_south is left without them
set annotations [string map {u_port_south u_port_west} $annotations]
