# Bad input of make dropin_check: c2_req_valid two M5 tracks (0.096 um)
# east of its release 1.0 place, in the final DEF and in the abstract
/^    - c2_req_valid + NET /,/;$/s/+ FIXED ( 172428 201324 ) N ;/+ FIXED ( 172524 201324 ) N ;/
/^  PIN c2_req_valid$/,/^  END c2_req_valid$/s/RECT  172\.416 201\.228 172\.44 201\.42 ;/RECT  172.512 201.228 172.536 201.42 ;/
