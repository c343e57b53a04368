`define S4RX_PROBES
