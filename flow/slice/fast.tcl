# Fast grade slice settings
