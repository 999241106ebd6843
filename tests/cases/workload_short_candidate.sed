# Bench fault for the loop figure: the 21st workload candidate gets two hits in station 2, so 54 combinations
/plan_track(crossing, road, 0.5 + 0.04/i\
        hits[2] = (count == 20) ? 2 : 3;
