# port3_credit is written as port3_credits.
s/^\(  [A-Z]* port3_credit\)$/\1s/
