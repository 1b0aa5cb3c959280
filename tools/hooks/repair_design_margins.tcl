# Design repair on the global routes with 20% of each slew and load limit in
# hand, also on the nets of ports under case analysis (scan_en reaches the
# clock gates' test enables as well as the flops), with the tool's own option
repair_design -case_ports -slew_margin 20 -cap_margin 20
