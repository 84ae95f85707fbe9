# Layout tool settings after the design is read

# Keep the default effort named, so that a change of the tool's default
# shows as a change of this file
set_effort normal
