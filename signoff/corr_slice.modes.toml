# Modes of release 1.0 and revision 2

[[mode]]
name = "PLAYBACK"
sdc = ["constraints/playback.sdc"]

[[mode]]
name = "REALTIME"
sdc = ["constraints/realtime.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/shift.sdc"]
