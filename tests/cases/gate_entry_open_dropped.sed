# file: cqe.sv
# says: flop u_nvme.
# The entry-in-progress term leaves core_wake, so the gate can close between submission
# beats and a later beat is taken on an edge that the gate holds back.
s/| *entry_open *|/|/
