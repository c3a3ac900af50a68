# laypnr settings for every layout stage

# High effort doubled the placed slack of the worst posting path (9 to 18 ps)
# for no more run time at this size.
set_effort high
