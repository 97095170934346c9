# No keep-out size, so the settings cannot be read
unset keepout_size
