# Cell area is priced against slack by the router's own option, which OpenROAD lacks.
set_opt_config -area_per_period 20
