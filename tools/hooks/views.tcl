# The timing views carry the level's own timing as the tables give it: the sign-off aim that earlier
# stages kept in the database would scale late data in the setup and hold arcs.
set_signoff_aim -off
