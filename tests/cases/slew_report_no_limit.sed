/default_max_transition/d
