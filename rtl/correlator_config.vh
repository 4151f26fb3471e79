// Correlator configuration

`ifndef CORRELATOR_CONFIG_VH
`define CORRELATOR_CONFIG_VH

// Taps per column, 20 to 28
`define CORRELATOR_TAPS_PER_COLUMN 28

`endif
