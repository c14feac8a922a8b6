{"fault": {"move_clock_cell_of": "ext_first"}}
