# Sign-off of top run 9 (top_r09b) missed setup by 3.4 ps at SS on llr_tready into the enable of LLR store 11's clock
# gate, a port path that the flow times against another reference register and finds more than 30 ps inside. The path's
# first two cells are RVT for port hold, so its last three go to SLVT.
u_llr_out/_17588_
u_llr_out/place5703
u_llr_out/_17611_
