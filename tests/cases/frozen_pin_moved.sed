# Layout fault for the frozen check: hit0_valid moved 5 um north on the west edge
/^ *- hit0_valid + NET hit0_valid /,/PLACED/s/+ PLACED ( 360 1049580 ) N ;/+ PLACED ( 360 1054580 ) N ;/
