{"runs": {"repeater_stage": 4.0}}
