# release 1.1 layout, the start of release 1.2: the closing run at 2d233d9 (make signoff with --record)
# figures from that run's sign-off report, hashes of its final layout and netlist
final.def sha256 8eaa303917060273dee173b755bfc67ccb8bffa4930403286a56da423ec5a44c
final.v sha256 20d6b7f7b4d252e7cce4e199f4671179db8c284b4cb38cf6347f438ec7669267
placed_cells 71336
wire_length_um 512378.129
setup_slack_ns 0.033358
hold_slack_ns 0.015477
