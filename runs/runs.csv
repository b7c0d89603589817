run,rtl,stage,cells,area_um2,die_um,utilization_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
stand_in_flow,top with stand-in units,placement,2899,6102,180.5 x 157.7,24,0,,,,,,flow_bring_up.rst
full_size_1,f946c84,synthesis,81983,17510,214.3 x 187.9,46.0,10.7,-17,,,,,first_full_placement.rst
full_size_1,f946c84,placement,86601,18888,214.3 x 187.9,49.4,11.6,17.5,0.0,3.5,,,first_full_placement.rst
clean_checkout,0caafcb,placement checks,66730,,200.1 x 177.1,49.2,,,,,,,first_full_placement.rst
