# Sourced by the top's floorplan hook (ENGINE_AIM_TCL); the setting is kept in the database.
set_signoff_aim -placed
