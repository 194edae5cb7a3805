# no buffers against crosstalk on slice inputs and wires over the slices, which no limit asks for
set_signoff_parts -noise_cures 0
