# make time-base-proof-fault: segment k's carry is set when segment 0 is two short of all ones,
# so the higher segments step one cycle early. The proof must fail on this time base.
s/{{(SEGMENT-1){1'b1}}, 1'b0}/{{(SEGMENT-2){1'b1}}, 2'b01}/
