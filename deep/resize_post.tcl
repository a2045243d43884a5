# long wires
# Run 15 routed the read data of the western rings to the readout and other long nets on Metal5 beside one
# another, where sign-off's extraction reads up to 0.33 fF/um, twice the layer's fitted mean: two read data
# registers drove 304 and 311 fF against the cell's 300 fF. The placement estimate has no neighbours, so repair
# also splits every wire longer than TRG_MAX_WIRE_UM, which keeps an unbuffered run under about 170 fF at that
# rate.
repair_design -max_wire_length $::env(TRG_MAX_WIRE_UM) -cap_margin $::env(CAP_MARGIN) \
    -slew_margin $::env(SLEW_MARGIN) -verbose
