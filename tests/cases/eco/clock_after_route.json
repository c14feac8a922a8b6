{"fault": {"clock_after_route": "ext_first"}}
