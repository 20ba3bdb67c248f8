# The ring strategy leaves out ring_out_data.
s/{ring_out_valid ring_out_data}/{ring_out_valid}/
