# The ring outputs' strategy names the credit clamp enable.
s/"ring_open\\\[\$index\\\]"/"credit_open\\[$index\\]"/
