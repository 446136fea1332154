# slew is repaired on the extracted wires only: buffers added on the global routes crowd the SRAM channels, and the
# router then leaves shorts there
set slew_on_global_routes 0
