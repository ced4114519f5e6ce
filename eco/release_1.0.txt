# release 1.0 layout, the start of every ECO: the closing run at 2298687 (make signoff with --record)
# figures from that run's sign-off report, hashes of its final layout and netlist
final.def sha256 cf44c50eeb3b3fffe40ccf2c59f2d6fff9313e500680d9522950b87ef13d2d13
final.v sha256 5d64ae036e989449b55306af4684a1dbe9f645416e833d5a2ebbc8fd9230f782
placed_cells 69505
wire_length_um 509207.313
setup_slack_ns 0.033548
hold_slack_ns 0.015477
