# resets of releases 1.0 to 1.8, both asserted asynchronously
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets on the shift clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through each domain's own reset synchronizer"

