# Design repair with the place-and-route tool's own option that also buffers
# ports under case analysis, so scan_en gets its buffer tree.
repair_design -case_ports
