# Scan shift at 100 MHz: the common constraints with every clock at 10 ns and scan_mode and scan_en held at 1.
set sdc_mode shift
source flow/cqe.sdc
