1,20s/^\*DESIGN "monreale_dmc"/*DESIGN "dmc_lane"/
