// Sizing and latency constants shared by the tile, the sequencer and the testbench.
`ifndef MXU_PARAMS_VH
`define MXU_PARAMS_VH

`define MXU_PRODUCTS 32 // products per tile per cycle
`define MXU_LATENCY 16  // edges from the activation port register to the accumulator write

`endif
