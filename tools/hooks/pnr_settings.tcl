# Settings of the place and route tool's own
set_thread_count 8
