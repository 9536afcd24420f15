# the router's repair buffers nets over hardened blocks against crosstalk,
# which no limit of the sign-off asks for; at the top that doubled the
# buffers of the links and crowded the channels
set_signoff_parts -noise_cures 0
