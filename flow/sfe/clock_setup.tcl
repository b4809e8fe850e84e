# clock wires are estimated on M5, where the tree is routed, in place of the platform's average
set_wire_rc -clock -layer M5
