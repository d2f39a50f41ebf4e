# clock wires on M5, whose resistance is under half the platform's default
set_wire_rc -clock -layer M5
