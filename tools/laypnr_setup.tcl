# laypnr buffers nets against crosstalk, which no limit of the project asks
# for. On a large top it took thousands of buffers and overflowed, so it is off.
set_signoff_parts -noise_cures 0
