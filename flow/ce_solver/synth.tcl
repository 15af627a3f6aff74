# Synthesis hook, run on the elaborated design

# In the RTL every register sits on group clock 0, so the gates of groups 1
# to 3 drive nothing until the scan flow moves flops onto them. Keep them.
setattr -set keep 1 t:ICGx*
