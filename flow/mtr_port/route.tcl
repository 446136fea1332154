# slew is repaired on the extracted wires only: buffers added on the global routes crowd the SRAM channels, and the
# router then leaves shorts there
set slew_on_global_routes 0

# the grid's straps beside the SRAM pins slow the rounds on the extracted wires: four left two slew faults (run 84)
set extracted_rounds 6
