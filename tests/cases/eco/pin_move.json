{"fault": {"shift_pin": "apr_valid"}}
