# Machakos-COR tile port budgets

# The top drives every tile input from a register and registers every output. Each budget below is the top's share
# of such a path, counted from the mean clock arrival, and the tile keeps 941 - 28 - budget.

# History words
# input delay 300 = strip read-data register clock-to-output 96 + up to 150 um of buffered wire across the strip and the 10 um gap 150 + margin 54
set_input_delay {*}$core -max 300 [get_ports {history_even_rd[*] history_odd_rd[*]}]
set_input_delay {*}$core -min 0 [get_ports {history_even_rd[*] history_odd_rd[*]}]
# output delay 300 = up to 150 um of buffered wire across the 10 um gap and the strip 150 + write-back register setup 40 + margin 110
set_output_delay {*}$core -max 300 [get_ports {history_even_wr[*] history_odd_wr[*]}]
set_output_delay {*}$core -min 0 [get_ports {history_even_wr[*] history_odd_wr[*]}]

# Counts, control and reset
# input delay 300 = feeder, control or reset register in the north strip, clock-to-output 96 + up to 150 um of buffered wire to the pin 150 + margin 54
set_input_delay {*}$core -max 300 [get_ports {count[*] control_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {count[*] control_* rst_n}]

# Column bus
# Both ends are tiles, so the two budgets share one path, split by where the logic is: 243 from the west tile's
# register to its east pin, 27 for the 10 um channel, and 643 for the word select in the east tile (941 - 28 in all).
# input delay 270 = west tile's column register to its east pin 243 + 10 um channel 27
set_input_delay {*}$core -max 270 [get_ports column_in_*]
set_input_delay {*}$core -min 0 [get_ports column_in_*]
# output delay 670 = 10 um channel 27 + east tile's west pin through its word select to its column register 643
set_output_delay {*}$core -max 670 [get_ports column_out_*]
set_output_delay {*}$core -min 0 [get_ports column_out_*]
