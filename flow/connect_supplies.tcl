# Port buffers and repair cells added after the power grid still need their supply pins joined.
global_connect
